Rebuild of release 1.0
======================

Release 1.1 is an ECO on the 1.0 layout, so the 1.0 database must still
come out of ``make`` from committed files. ``make signoff`` was run as a
new user would: in a fresh clone of commit cffc0ae, with an empty build,
on 8 threads, beside other runs on the same machine. It took 3 h 15 min
in one uninterrupted run (09:16 to 12:31), of which the flow to GDS took
54 min, and it ended with "SIGNOFF PASS smar: 30 passed" and "the command
and every own check passed".

Its figures equal those of release 1.0 in ``runs/signoff.csv`` exactly:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Rebuild
   * - Setup slack
     - +0.062266 ns
     - +0.062266 ns
   * - Hold slack
     - +0.049767 ns
     - +0.049767 ns
   * - Power
     - 71.09 mW
     - 71.09 mW
   * - Synthesised cells
     - 49,482
     - 49,482
   * - Wire
     - 3,271,386 um
     - 3,271,386 um
   * - IR drop, sign-off
     - 0.694%
     - 0.694%
   * - IR drop, own check (VDD, fast, 124.56 mW)
     - 0.966%
     - 0.966%
   * - clk insertion and skew, slow
     - 2.693 ns, 0.404 ns
     - 2.693 ns, 0.404 ns

The timing ECO again met after one round, with the same 38 slew misses of
the BIST enable before it. The GDS files differ in their MD5 sums
(037560e9 for the rebuild, 213ab116 for the release run) only because a
GDS file carries the date on which each cell was written.
``scripts/gds_digest.py`` hashes every record with the dates left out, and
gives 9803ab8983fa668dc723e6d6a807dc74 for both, over 7,215,316 records
and 340 date stamps, so the rebuilt 1.0 GDS equals the released one.
``tests/cases/gds_digest_cases.sh`` shows the digest passing on a copy with
new dates and failing on a copy with one coordinate changed and on a cut
file. The release 1.1 sign-off compares the 1.0 GDS that it rebuilds with
this digest.
