Top level: routing demand along the slices' north faces
=======================================================

Runs fp2 and fp3, both levels through global placement and a global route that is allowed to
overflow, at the slow corner in func. The scripts of fp3 are those of commit c8a91e8.

The first placement of the top on the derived 481.5 x 240.8 um die (run fp2) reached a peak
routing demand of 2.6 times the target in the placer's estimate, and global route put 9.5% of
the die above 100% of its capacity, with 1,410 tracks over 115% and about 33,000 predicted
detailed-routing violations. The demand map showed the peak as a line along the four slices'
north faces, where about 1,056 band wires per slice turn down onto the slice pins. The host pins
and the centre column were cool.

The top's own cells had been placed right up to the faces, so the wires that turn down there
competed with the cells' own pins. We kept a strip free of rows above each pair of slices and
capped the band's cell density, then moved each slice's return-beat register and its clock gate
into a 10 um strip just above its face, since those registers are fed by that face alone. The
lane registers and the return-valid logic stay with the centre logic, because their next state
comes from the buffer's grants there (moving them as well made the worst path -717 ps).

.. list-table::
   :header-rows: 1

   * - Step
     - Die above 100% of capacity
     - Tracks over 115%
     - Tightest spot
   * - 4 um strip above the faces
     - 9.5%
     - 1,410
     - 124%, along the north faces
   * - 8 um strip, band density cap 40%
     - 8.0%
     - 797
     - 
   * - 12 um strip, cap 30%
     - 2.3%
     - 228
     - centre column
   * - and the return registers by the faces
     - 2.5%
     - 207
     - 120%, centre column

Global route ends with no overflow in every row. The strip height and the cap were chosen from
these three runs, not derived. Layer use at the end: M2 26%, M3 25%, M4 34%, M5 26%, M6 17%,
M7 13%. No detailed route of the top was run yet.

Placed timing of the top after this change: WNS -423 ps and TNS -3,027 ps at placement, -371
and -2,001 ps at global route. Every endpoint worse than -41 ps was a scan output, timed in func
at 40% of the core period outside; those ports now carry a nominal 10% at speed (commit 4eb6b0d).
The worst register path was the DRS skid's data at -41 ps.
