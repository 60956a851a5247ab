Run r25: release 1.1.1 built in one invocation from an empty build folder
==========================================================================

Run r25 rebuilds release 1.1.1 from committed files alone. In a clean clone of commit c1c1d52,
with build/ a link to an empty folder, one command ran every stage from synthesis to the hand-off
views, sign-off with ``--record`` and every own check::

    make signoff HANDOFF_RUN=r25 SIGNOFF_RUN_ARGS=--record

No stage input differs between 357e393 (run r24's last invocation) and c1c1d52. The commits in
between change only documents and the README.

Result
------

- Sign-off ended ``SIGNOFF PASS lisboa_acq: 27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record``. ``make signoff``'s summary gave 25 steps passed and 0 failed
  (r25_signoff_excerpt.txt).
- Wall time was 2 h 50 min 42 s (09:35 to 12:26 UTC, 24 December 2026). The flow took 7,782 s and
  the sign-off run 2,039 s, side by side with the own checks. GNU time gave 40.5 GB as the largest
  process's peak resident memory, and the detailed router reported its own peak as 39,593 MB
  (42 min 20 s of routing).
- ``--record`` wrote the same 15 figures to runs/signoff.csv as run r24 did, so the file is
  unchanged:

  - setup slack +15.0 ps at SS and hold slack +1.1 ps at FF;
  - power 83.576 mW;
  - cell area 15,471 um2;
  - wire length 683,896 um;
  - 68,373 timed endpoints.

Against run r24
---------------

Every figure read from the flow log equals r24's:

- the repair, global-route, threshold-voltage repair and leakage recovery lines, including the
  57,783 swaps and leakage at SS falling from 869.5 to 442.7 uW;
- hold at FF alone, 1.34 and 1.12 ps;
- port skew after the tree and on the final views;
- idle power, 12.6% at SS (1.763 against 14.024 mW);
- IR, 4.003 mV on VSS and 3.741 mV on VDD.

In the hand-off manifest (r25_handoff_manifest.txt against r24_handoff_manifest.txt), these files
have the same checksums:

- the netlists;
- the LEF;
- the scan description;
- the three timing views;
- both SDC files;
- the IR tables.

These files differ:

- the three SPEF files, whose only difference is the ``*DATE`` line (compared with diff);
- the GDS, of the same size to the byte. A byte compare (cmp -l) found 932 differing bytes, and
  a record walk of the file's first 2.3 MB put every one in the date fields of its BGNLIB and
  BGNSTR records. The layout was not compared by XOR;
- the IR check's report.json and workload log, whose differences are run times and the clone's
  path (compared with diff).
