IR drop records
===============

Each folder here is written by ``scripts/ir_maps.py`` from one sign-off run's IR results and the
layouts' DEF files (``make own-ir`` for the current build, ``--label`` naming the folder): the
maps of each level and rail, ``rails.csv`` with the worst drop of each level and of the top and
each slice added, ``clock_cells.csv`` with the drop at every clock buffer and clock gate, and
``summary.rst``.

============== ============================================================================
Folder         Grid and feed
============== ============================================================================
t11, t13       early top grids, fed at the M9 straps' ends on the die edge
top-signoff-4  the signed-off top (commit bb2440b), fed at the bump pads with the slices'
               own power
signoff-6      both levels of the clean run of commit 3475f8c: the slice's row-end M5 pairs
               and the top's second centre-column M6 pairs (record: runs/clock_and_grid.rst)
t32, t33       trial tops with the centre column's M6 twice as wide (every pair, own pairs
               only), the slices at the power of signoff-6
release-1      both levels of the release 1.0 run of commit 0b429da (the layouts of
               signoff-6)
t39            the centre column's M6 twice as wide on slice s32, the slices at s32's power
               (record: runs/clock_and_grid.rst)
release-2      both levels of the release 1.1 run of commit 96a373e (the layouts of s32 and
               t39)
t45            the top with its clock cells on the M5 pairs, M5 pairs between the core's in
               the centre column and M7 pairs level with the slices, on the released slice
               (record: runs/clock_and_grid.rst)
t46            the whole sign-off runs s35 and t46 of the layouts of the stopped release
               run release-3 (byte for byte those of s34 and t45), the top with the slice's
               own report (record: runs/release_3.rst)
release-5      both levels of the release run of commit 81e5b2d, with the round-robin RTL
               and the frozen slice core (layouts s38 and t52; record:
               runs/progress_and_tap.rst)
============== ============================================================================
